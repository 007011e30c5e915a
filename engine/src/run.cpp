#include "dome/run.h"

#include <algorithm>
#include <cmath>
#include <fstream>
#include <functional>
#include <iomanip>
#include <memory>
#include <set>
#include <sstream>
#include <system_error>
#include <thread>

#include "dome/balance.h"
#include "dome/build.h"
#include "dome/graph.h"
#include "dome/check.h"
#include "dome/correction.h"
#include "dome/error.h"
#include "dome/incremental.h"
#include "dome/place.h"
#include "dome/solution.h"

namespace dome {

namespace {

// Spread of the predicted latencies per clock, mode and corner.
std::vector<std::string> spreadLines(const Problem& problem, const Predictions& predictions,
                                     std::vector<std::string>* targets) {
    std::map<std::tuple<std::string, std::string, int>, std::vector<double>> groups;
    for (auto& reach : problem.reaches) {
        int sink = static_cast<int>(problem.sink(reach.sink) - problem.sinks.data());
        for (size_t k = 0; k < problem.corners.size(); ++k)
            groups[{reach.clock, reach.mode, static_cast<int>(k)}].push_back(
                predictions.at({sink, reach.mode, static_cast<int>(k)}).rise);
    }
    std::vector<std::string> lines;
    for (auto& group : groups) {
        auto& values = group.second;
        double low = *std::min_element(values.begin(), values.end());
        double high = *std::max_element(values.begin(), values.end());
        std::ostringstream line;
        line << std::fixed << std::setprecision(2) << std::get<0>(group.first) << " " << std::get<1>(group.first) << " "
             << problem.corners[std::get<2>(group.first)];
        if (targets) targets->push_back("target " + line.str() + " " + std::to_string(0.5 * (low + high)).substr(0, 10));
        line << " pins " << values.size() << " min " << low << " max " << high << " spread " << high - low;
        lines.push_back(line.str());
    }
    return lines;
}

double worstSpread(const Problem& problem, const Predictions& predictions) {
    std::map<std::tuple<std::string, std::string, int>, std::pair<double, double>> range;
    for (auto& reach : problem.reaches) {
        int sink = static_cast<int>(problem.sink(reach.sink) - problem.sinks.data());
        for (size_t k = 0; k < problem.corners.size(); ++k) {
            double latency = predictions.at({sink, reach.mode, static_cast<int>(k)}).rise;
            auto& r = range.emplace(std::make_tuple(reach.clock, reach.mode, static_cast<int>(k)), std::make_pair(1e18, -1e18))
                          .first->second;
            r.first = std::min(r.first, latency);
            r.second = std::max(r.second, latency);
        }
    }
    double worst = 0;
    for (auto& entry : range) worst = std::max(worst, entry.second.second - entry.second.first);
    return worst;
}

const double kStopSpread = 4.0;
// The specification's skew bar, which no trunk may miss to save slew
const double kSkewBar = 10.0;


// Pins of every clock, mode and corner over the stop spread that lie more
// than half of it from the middle, each with the merge that left it there.
// The merge residuals are taken from the predictions as written, so that a
// round which keeps the trunk and its predictions writes the same records.
std::vector<std::string> missRecords(const Problem& problem, const Predictions& predictions,
                                     const std::map<std::pair<int, int>, MergeRecord>& merges, const Graph& graph) {
    std::map<std::tuple<std::string, std::string, int>, std::vector<std::pair<double, int>>> groups;
    std::set<std::tuple<int, std::string, std::string>> reached;  // sink, mode, clock
    for (auto& reach : problem.reaches) {
        int sink = static_cast<int>(problem.sink(reach.sink) - problem.sinks.data());
        reached.insert({sink, reach.mode, reach.clock});
        for (size_t k = 0; k < problem.corners.size(); ++k)
            groups[{reach.clock, reach.mode, static_cast<int>(k)}].push_back(
                {predictions.at({sink, reach.mode, static_cast<int>(k)}).rise, sink});
    }

    // Mean written latency of one side's sinks of a clock in a mode, per corner
    auto sideMean = [&](const std::vector<int>& sinks, const std::string& clock, const std::string& mode,
                        std::vector<double>& mean) {
        mean.assign(problem.corners.size(), 0.0);
        int count = 0;
        for (int sink : sinks) {
            if (!reached.count({sink, mode, clock})) continue;
            for (size_t k = 0; k < problem.corners.size(); ++k)
                mean[k] += predictions.at({sink, mode, static_cast<int>(k)}).rise;
            ++count;
        }
        for (auto& value : mean) value /= std::max(count, 1);
        return count > 0;
    };

    std::vector<std::string> lines;
    for (auto& group : groups) {
        auto& values = group.second;
        const std::string& clock = std::get<0>(group.first);
        const std::string& mode = std::get<1>(group.first);
        double low = 1e18, high = -1e18;
        for (auto& value : values) {
            low = std::min(low, value.first);
            high = std::max(high, value.first);
        }
        if (high - low <= kStopSpread + 1e-9) continue;
        double middle = 0.5 * (low + high);
        int k = std::get<2>(group.first);
        for (auto& value : values) {
            double deviation = value.first - middle;
            if (std::fabs(deviation) <= 0.5 * kStopSpread + 1e-9) continue;

            // The merge on the pin's path with the largest residual at this corner
            const MergeRecord* worst = nullptr;
            std::string against;
            std::vector<double> worstResidual;
            for (auto& entry : merges) {
                const MergeRecord& record = entry.second;
                size_t own = record.sinks.size();
                for (size_t s = 0; s < record.sinks.size(); ++s)
                    if (std::find(record.sinks[s].begin(), record.sinks[s].end(), value.second) != record.sinks[s].end())
                        own = s;
                std::vector<double> mine, other;
                if (own == record.sinks.size() || !sideMean(record.sinks[own], clock, mode, mine)) continue;
                for (size_t s = 0; s < record.sinks.size(); ++s) {
                    if (s == own || !sideMean(record.sinks[s], clock, mode, other)) continue;
                    std::vector<double> residual(mine.size());
                    for (size_t c = 0; c < mine.size(); ++c) residual[c] = mine[c] - other[c];
                    if (!worst || std::fabs(residual[k]) > std::fabs(worstResidual[k]) + 1e-9) {
                        worst = &record;
                        against = record.sides[s];
                        worstResidual = residual;
                    }
                }
            }
            bool met = true;
            for (double residual : worstResidual) met = met && std::fabs(residual) <= 0.5 + 1e-9;
            std::ostringstream line;
            line << std::fixed << std::setprecision(2) << "miss " << problem.sinks[value.second].name << " " << mode
                 << " " << problem.corners[k] << " " << deviation << " ";
            line << (deviation > 0 ? "late" : "early") << " in a " << high - low << " ps spread";
            if (worst && !met) {
                const Node& at = graph.nodes[worst->node];
                line << ", no stage and detour pair at the merge at " << at.x << " " << at.y
                     << " reaches both corners, leaving it " << worstResidual[k] << " ps against " << against;
            } else {
                line << ", every merge on its path met its tolerance and their residuals add up";
            }
            lines.push_back(line.str());
        }
    }
    return lines;
}

std::vector<Rules> allRules() {
    std::vector<Rules> rules(5);
    for (size_t k = 1; k < rules.size(); ++k) {
        rules[k].lowRatioChains = true;
        rules[k].spareStages = 2;
        rules[k].maxStages = 20;
    }
    rules[2].pairByDelay = false;
    rules[3].pairByDelay = false;
    rules[3].spareStages = 1;
    rules[4].latencyFirst = true;
    return rules;
}

Rules rulesNamed(const std::string& name, const std::string& where) {
    for (auto& rules : allRules())
        if (rules.name() == name) return rules;
    throw InputError(where + ": rule set '" + name + "' is not one of the engine's");
}

// Tree nodes breadth first from the driver, children in graph-node order.
// Every round writes its trees in this order, so that a tree rebuilt from
// the knob records names its buffers and nets as the round that wrote them.
Tree canonical(const Tree& tree) {
    std::vector<int> order = {0};
    for (size_t i = 0; i < order.size(); ++i) {
        std::vector<int> children = tree.nodes[order[i]].children;
        std::sort(children.begin(), children.end(),
                  [&](int a, int b) { return tree.nodes[a].node < tree.nodes[b].node; });
        order.insert(order.end(), children.begin(), children.end());
    }
    std::vector<int> index(tree.nodes.size(), -1);
    for (size_t i = 0; i < order.size(); ++i) index[order[i]] = static_cast<int>(i);
    Tree result = tree;
    result.nodes.clear();
    for (int old : order) {
        TreeNode node = tree.nodes[old];
        node.parent = node.parent >= 0 ? index[node.parent] : -1;
        node.children.clear();
        for (int child : tree.nodes[old].children) node.children.push_back(index[child]);
        std::sort(node.children.begin(), node.children.end());
        result.nodes.push_back(node);
    }
    return result;
}

// Merge sides of a tree: the tree nodes from each merge point down to the
// side's root, the next load or merge
std::vector<std::vector<int>> mergeSides(const Tree& tree) {
    std::vector<std::vector<int>> sides;
    for (size_t m = 0; m < tree.nodes.size(); ++m) {
        if (tree.nodes[m].children.size() < 2) continue;
        for (int child : tree.nodes[m].children) {
            std::vector<int> side = {static_cast<int>(m)};
            for (int at = child;; at = tree.nodes[at].children[0]) {
                side.push_back(at);
                const TreeNode& n = tree.nodes[at];
                if (n.sink >= 0 || n.mux >= 0 || n.children.size() != 1) break;
            }
            sides.push_back(side);
        }
    }
    return sides;
}

std::vector<std::string> knobRecords(const Problem& problem, const Graph& graph, const Trunk& trunk) {
    std::vector<std::string> lines;
    for (auto& tree : trunk.trees)
        for (auto& side : mergeSides(tree)) {
            const Node& at = graph.nodes[tree.nodes[side.front()].node];
            std::ostringstream line;
            line << std::fixed << std::setprecision(3) << "knob " << problem.nets[tree.net].name << " " << at.x << " "
                 << at.y;
            for (int i : side) line << " " << tree.nodes[i].node;
            lines.push_back(line.str());
            for (size_t j = 1; j + 1 < side.size(); ++j) {
                const TreeNode& n = tree.nodes[side[j]];
                if (n.buffer.empty()) continue;
                std::ostringstream cell;
                cell << std::fixed << std::setprecision(3) << "knobcell " << n.node << " " << n.buffer << " "
                     << n.placement.x << " " << n.placement.y << " " << n.placement.orientation << " "
                     << (n.stage ? "stage" : "repeater");
                lines.push_back(cell.str());
            }
        }
    return lines;
}

Placement placementOf(const Problem& problem, const KnobCell& cell) {
    const BufferCell* buffer = problem.buffer(cell.cell);
    Placement placement;
    placement.cell = cell.cell;
    placement.x = cell.x;
    placement.y = cell.y;
    placement.orientation = cell.orientation;
    PinAccess in = cellPinAccess(problem, cell.cell, buffer->input, cell.x, cell.y, cell.orientation, buffer->width);
    PinAccess out = cellPinAccess(problem, cell.cell, buffer->output, cell.x, cell.y, cell.orientation, buffer->width);
    placement.inputX = in.x;
    placement.outputX = out.x;
    placement.inputY = snap(0.5 * (in.y0 + in.y1));
    placement.outputY = snap(0.5 * (out.y0 + out.y1));
    return placement;
}

// One candidate trunk with everything that refers to it
struct Attempt {
    Rules rules;
    std::unique_ptr<Graph> graph;
    std::unique_ptr<Engine> engine;
    std::unique_ptr<Builder> builder;
    std::unique_ptr<Trunk> trunk;
    std::unique_ptr<Balancer> initial, again, retune;
    std::vector<int> built;
    Evaluation evaluation;
    Predictions model;  // latencies before the anchors' correction
    double spread = 0, cap = 0;
    std::ostringstream log;
    std::exception_ptr error;

    // An incremental trunk: how its rebuilt loads are led, what it carried
    // over and released, the base's anchors of its kept sinks, and the most
    // its kept sinks moved at any clock, mode and corner (ps)
    Branch::Lead lead = Branch::ownLoads;
    Transfer transfer;
    Anchors baseAnchors;
    double moved = 0;

    Balancer& balancer() { return retune ? *retune : again ? *again : *initial; }
};

// An anchor as its record gives it back to the next round. A round predicts
// with the rounded figures, because a gain off by 0.0005 moved a pin retuned
// by 60 ps over the 0.02 ps that the next round's replay allows.
Anchor asWritten(Anchor anchor) {
    for (double* value : {&anchor.model, &anchor.measured, &anchor.gain}) {
        std::ostringstream text;
        text << std::fixed << std::setprecision(3) << *value;
        *value = std::stod(text.str());
    }
    return anchor;
}

// Timing of the kept trunk: model latencies, corrected predictions, spread
// and capacitance
void evaluateAttempt(Attempt& attempt, const Problem& problem, const Anchors& anchors) {
    for (auto& tree : attempt.trunk->trees) tree = canonical(tree);
    attempt.evaluation = evaluate(*attempt.engine, *attempt.trunk);
    attempt.model = attempt.evaluation.predictions;
    // Predictions are kept as the solution writes them, to 0.01 ps, so that
    // the next round's anchors reproduce them exactly.
    for (auto& entry : attempt.evaluation.predictions) {
        double latency = corrected(anchors, std::get<0>(entry.first), std::get<1>(entry.first), std::get<2>(entry.first),
                                   entry.second.rise);
        std::ostringstream text;
        text << std::fixed << std::setprecision(2) << latency;
        entry.second.rise = std::stod(text.str());
    }
    attempt.spread = worstSpread(problem, attempt.evaluation.predictions);
    attempt.cap = attempt.evaluation.wireCap + attempt.evaluation.pinCap;
}

// Graph, engine and builder of an attempt, and its trunk with the ports and
// mux pins only
void startAttempt(Attempt& attempt, const Problem& problem, const Models& models) {
    attempt.graph = std::make_unique<Graph>(buildGraph(problem));
    attempt.engine = std::make_unique<Engine>(problem, models, *attempt.graph);
    attempt.engine->rules = attempt.rules;
    attempt.builder = std::make_unique<Builder>(*attempt.engine);
    attempt.trunk = std::make_unique<Trunk>(attempt.builder->start());
}

void build(Attempt& attempt, const Problem& problem, const Models& models, const Anchors& anchors) {
    std::ostringstream& log = attempt.log;
    startAttempt(attempt, problem, models);
    Graph& graph = *attempt.graph;
    Engine& engine = *attempt.engine;
    Builder& builder = *attempt.builder;
    Trunk& trunk = *attempt.trunk;

    // Shared trees, mux output nets first, each balanced as soon as it is
    // built so that the trees above see the latency behind the mux. That
    // first balance ignores the timer's corrections, so every build under
    // one rule set draws the same topology, which the knob records of a
    // later round are laid on.
    static const Anchors none;
    attempt.initial = std::make_unique<Balancer>(engine, builder, trunk, none);
    Balancer& initial = *attempt.initial;
    std::vector<int>& built = attempt.built;
    for (int net : builder.order()) {
        int t = builder.addTree(trunk, net, log);
        log << "tree " << problem.nets[net].name << ": " << trunk.trees[t].nodes.size() << " nodes, trunk "
            << initial.trunkCap() << " fF before balance\n";
        initial.balanceTree(t, log);
        built.push_back(t);

        // Arrival at every buffer and load after the first balance
        const Tree& tree = trunk.trees[t];
        std::string pin = tree.sourceMux >= 0 ? problem.muxes[tree.sourceMux].inputByClock.begin()->second : "";
        double slew = tree.sourceMux >= 0 ? 30 : problem.inputSlew(problem.nets[tree.net].driver);
        std::vector<TreeTiming> timing;
        for (size_t k = 0; k < problem.corners.size(); ++k)
            timing.push_back(engine.time(tree, static_cast<int>(k), 0, 0, slew, slew, pin));
        for (size_t i = 1; i < tree.nodes.size(); ++i) {
            const TreeNode& n = tree.nodes[i];
            if (n.buffer.empty() && n.sink < 0 && n.mux < 0) continue;
            const Node& at = graph.nodes[n.node];
            log << "arrival " << problem.nets[tree.net].name << " " << at.x << " " << at.y << " ";
            if (n.sink >= 0) log << problem.sinks[n.sink].name;
            else if (n.mux >= 0) log << problem.muxes[n.mux].instance << "/" << n.pin;
            else log << n.buffer << (n.stage ? " stage" : "");
            for (size_t k = 0; k < timing.size(); ++k)
                log << " " << problem.corners[k] << " " << timing[k].rise[i] << " slew " << timing[k].riseSlew[i];
            log << "\n";
        }
    }

    // A rebuild balances the new trunk once more with the timer's
    // corrections, moving only the merges they put off balance.
    if (!anchors.empty()) {
        attempt.again = std::make_unique<Balancer>(engine, builder, trunk, anchors);
        log << "balance again with the timer's corrections\n";
        for (int t : built) attempt.again->balanceTree(t, log, true);
    }
    evaluateAttempt(attempt, problem, anchors);
}

// Lays the previous round's merge sides on a trunk built under its rule set.
// Every side of the trunk must have exactly one knob record.
void replayKnobs(Attempt& attempt, const Problem& problem, const PreviousSolution& previous, const std::string& path) {
    Graph& graph = *attempt.graph;
    Builder& builder = *attempt.builder;
    Trunk& trunk = *attempt.trunk;
    const std::string misfit = path + ": the knob records do not fit the trunk of rule " + previous.rule;
    auto indexOf = [](const Tree& tree, int node) {
        for (size_t i = 0; i < tree.nodes.size(); ++i)
            if (tree.nodes[i].node == node) return static_cast<int>(i);
        return -1;
    };

    // Sides of the trunk as built, their wire and buffers released
    std::vector<std::set<std::pair<int, int>>> open(trunk.trees.size());
    for (size_t t = 0; t < trunk.trees.size(); ++t) {
        const Tree& tree = trunk.trees[t];
        for (auto& side : mergeSides(tree)) {
            open[t].insert({tree.nodes[side.front()].node, tree.nodes[side.back()].node});
            for (size_t j = 1; j + 1 < side.size(); ++j) {
                const TreeNode& n = tree.nodes[side[j]];
                if (builder.owner[n.node] == tree.net) builder.owner[n.node] = -1;
                if (!n.buffer.empty()) builder.sites.release(n.placement);
            }
        }
    }

    // Each side as recorded
    std::vector<std::vector<PathChange>> changes(trunk.trees.size());
    std::vector<std::pair<const KnobSide*, int>> knobTree;
    for (auto& knob : previous.knobs) {
        int t = -1;
        for (size_t u = 0; u < trunk.trees.size(); ++u)
            if (problem.nets[trunk.trees[u].net].name == knob.net) t = static_cast<int>(u);
        if (t < 0) throw InputError(misfit + " (" + knob.where + ": no tree for net " + knob.net + ")");
        for (int node : knob.path)
            if (node >= static_cast<int>(graph.nodes.size()))
                throw InputError(misfit + " (" + knob.where + ": graph node " + std::to_string(node) + " does not exist)");
        const Node& at = graph.nodes[knob.path.front()];
        if (std::fabs(at.x - knob.x) > 0.0015 || std::fabs(at.y - knob.y) > 0.0015)
            throw InputError(misfit + " (" + knob.where + ": graph node " + std::to_string(knob.path.front()) +
                             " is not at the merge point)");
        if (!open[t].erase({knob.path.front(), knob.path.back()}))
            throw InputError(misfit + " (" + knob.where + ": no such merge side, or a second record for it)");
        for (size_t i = 1; i < knob.path.size(); ++i) {
            bool joined = false;
            for (const Edge& edge : graph.adjacency[knob.path[i - 1]]) joined = joined || edge.to == knob.path[i];
            if (!joined)
                throw InputError(misfit + " (" + knob.where + ": graph nodes " + std::to_string(knob.path[i - 1]) + " and " +
                                 std::to_string(knob.path[i]) + " are not neighbours)");
        }

        const Tree& tree = trunk.trees[t];
        int merge = indexOf(tree, knob.path.front()), bottom = indexOf(tree, knob.path.back());
        if (merge < 0 || bottom < 0)
            throw InputError(misfit + " (" + knob.where + ": the side's ends are not in the tree of net " + knob.net + ")");
        std::vector<int> current;
        for (int i = bottom; i >= 0; i = tree.nodes[i].parent) {
            current.push_back(tree.nodes[i].node);
            if (i == merge) break;
        }
        std::reverse(current.begin(), current.end());
        if (current != knob.path) changes[t].push_back({merge, bottom, knob.path});
        knobTree.push_back({&knob, t});
    }

    // Every moved side of a tree at once
    for (size_t t = 0; t < trunk.trees.size(); ++t)
        if (!changes[t].empty()) trunk.trees[t] = replacePaths(trunk.trees[t], graph, changes[t]);

    // Buffers of each side as recorded
    for (auto& entry : knobTree) {
        const KnobSide& knob = *entry.first;
        Tree& tree = trunk.trees[entry.second];
        std::map<int, const KnobCell*> cells;
        for (auto& cell : knob.cells) cells[cell.node] = &cell;
        for (size_t j = 1; j + 1 < knob.path.size(); ++j) {
            int at = indexOf(tree, knob.path[j]);
            if (at < 0)
                throw InputError(misfit + " (" + knob.where + ": graph node " + std::to_string(knob.path[j]) +
                                 " is not on the redrawn side)");
            TreeNode& n = tree.nodes[at];
            auto found = cells.find(knob.path[j]);
            if (found == cells.end()) {
                n.buffer.clear();
                n.stage = false;
                n.placement = Placement();
                continue;
            }
            n.buffer = found->second->cell;
            n.stage = found->second->stage;
            n.placement = placementOf(problem, *found->second);
            cells.erase(found);
        }
        if (!cells.empty())
            throw InputError(misfit + " (" + knob.where + ": a knobcell record names graph node " +
                             std::to_string(cells.begin()->first) + ", which lies off the side)");
    }
    for (size_t t = 0; t < trunk.trees.size(); ++t)
        if (!open[t].empty())
            throw InputError(misfit + " (net " + problem.nets[trunk.trees[t].net].name + " has " +
                             std::to_string(open[t].size()) + " merge sides without a knob record)");

    // Wire and buffers as recorded, held again
    for (auto& tree : trunk.trees)
        for (auto& side : mergeSides(tree))
            for (size_t j = 1; j + 1 < side.size(); ++j) {
                const TreeNode& n = tree.nodes[side[j]];
                builder.owner[n.node] = tree.net;
                if (!n.buffer.empty()) builder.sites.occupy(n.placement, problem.buffer(n.buffer)->width);
            }
}

// The trunk laid from a previous solution must give its predictions back.
void checkReplay(const Attempt& attempt, const Problem& problem, const PreviousSolution& previous, const std::string& path) {
    for (auto& entry : attempt.evaluation.predictions) {
        auto key = std::make_tuple(problem.sinks[std::get<0>(entry.first)].name, std::get<1>(entry.first),
                                   problem.corners[std::get<2>(entry.first)]);
        auto written = previous.predicted.find(key);
        if (written != previous.predicted.end() && std::fabs(written->second.latency - entry.second.rise) > 0.02) {
            std::ostringstream message;
            message << path << ": its knob records under rule " << previous.rule << " give " << std::get<0>(key) << " "
                    << std::get<1>(key) << " " << std::get<2>(key) << " " << std::fixed << std::setprecision(2)
                    << entry.second.rise << " ps, where it predicts " << written->second.latency << " ps";
            throw InputError(message.str());
        }
    }
}

// Builds every attempt with `work`, each in a thread of its own. This thread
// only waits meanwhile, and a thread that cannot start leaves its attempt to
// this one. An attempt's error is kept with it.
void buildSideBySide(std::vector<std::unique_ptr<Attempt>>& attempts, const std::function<void(Attempt&)>& work,
                     std::ostream& log) {
    auto attemptBuild = [&work](Attempt& attempt) {
        takeCore();
        try {
            work(attempt);
        } catch (...) {
            attempt.error = std::current_exception();
        }
        giveCores(1);
    };
    giveCores(1);
    std::vector<std::thread> threads;
    size_t started = 0;
    try {
        for (; started < attempts.size(); ++started)
            threads.emplace_back(attemptBuild, std::ref(*attempts[started]));
    } catch (const std::system_error&) {
        log << "only " << started << " threads started, the other candidates are built in turn\n";
    }
    for (size_t k = started; k < attempts.size(); ++k) attemptBuild(*attempts[k]);
    for (auto& thread : threads) thread.join();
    takeCore();
}

// The best attempt by `better` of those built without error. The log has a
// line for each, and one whose build found no solution is left out.
Attempt* keepBest(std::vector<std::unique_ptr<Attempt>>& attempts, const std::function<std::string(const Attempt&)>& name,
                  const std::function<void(const Attempt&, std::ostream&)>& describe,
                  const std::function<bool(const Attempt&, const Attempt&)>& better, std::ostream& log) {
    Attempt* kept = nullptr;
    for (auto& attempt : attempts) {
        if (attempt->error) {
            try {
                std::rethrow_exception(attempt->error);
            } catch (const NoSolution& error) {
                log << name(*attempt) << ": no solution, " << error.what() << "\n";
                continue;
            }
        }
        log << name(*attempt) << ": worst spread " << attempt->spread << " ps, trunk " << attempt->cap << " fF";
        describe(*attempt, log);
        log << "\n";
        if (!kept || better(*attempt, *kept)) kept = attempt.get();
    }
    if (!kept) std::rethrow_exception(attempts.front()->error);
    return kept;
}

// Candidate trunks, one per rule set, side by side. The balance reacts
// strongly to small changes of the construction rules, and no one set wins
// on every problem.
Attempt* buildCandidates(std::vector<std::unique_ptr<Attempt>>& attempts, const Problem& problem, const Models& models,
                         const Anchors& anchors, std::ostream& log) {
    for (auto& rules : allRules()) {
        attempts.push_back(std::make_unique<Attempt>());
        attempts.back()->rules = rules;
    }
    buildSideBySide(attempts, [&](Attempt& attempt) { build(attempt, problem, models, anchors); }, log);

    // A trunk within the skew bar first, then one within the planned slew,
    // then one that meets the stop spread, the lightest of those; where none
    // meets it, the smallest spread. The planned slew keeps a margin under the
    // limit, and on the second arrangement a rebuild took a 174.9 ps trunk
    // within it over a 7.6 ps trunk 1.2 ps beyond it.
    auto slewMet = [](const Attempt& a) { return a.evaluation.worstSlew <= a.engine->slewTarget + 1e-9; };
    auto spreadMet = [](const Attempt& a) { return a.spread <= kStopSpread + 1e-9; };
    auto usable = [](const Attempt& a) { return a.spread <= kSkewBar + 1e-9; };
    auto name = [](const Attempt& a) { return "rule " + a.rules.name(); };
    auto describe = [](const Attempt& a, std::ostream& out) { out << ", worst slew " << a.evaluation.worstSlew << " ps"; };
    auto better = [&](const Attempt& a, const Attempt& b) {
        return usable(a) != usable(b)       ? usable(a)
               : slewMet(a) != slewMet(b)     ? slewMet(a)
               : spreadMet(a) != spreadMet(b) ? spreadMet(a)
               : spreadMet(a)                 ? a.cap < b.cap - 1e-9
                                              : a.spread < b.spread - 1e-9;
    };
    Attempt* kept = keepBest(attempts, name, describe, better, log);
    log << "rule " << kept->rules.name() << " kept\n";
    log << kept->log.str();
    return kept;
}

Anchors anchorsByIndex(const Problem& problem,
                       const std::map<std::tuple<std::string, std::string, std::string>, Anchor>& byName) {
    Anchors anchors;
    for (auto& entry : byName) {
        int sink = static_cast<int>(problem.sink(std::get<0>(entry.first)) - problem.sinks.data());
        int corner = static_cast<int>(std::find(problem.corners.begin(), problem.corners.end(), std::get<2>(entry.first)) -
                                      problem.corners.begin());
        anchors[{sink, std::get<1>(entry.first), corner}] = entry.second;
    }
    return anchors;
}

// The run that drew the trunk an incremental run keeps: its problem with the
// mux placed as that run placed it, and its kept trunk laid again from its
// solution as a later round would lay it
struct Base {
    Problem problem;
    Models models;
    Attempt attempt;
    PreviousSolution solution;
    WrittenSolution written;
    Anchors anchors;
    std::map<std::pair<int, int>, MergeRecord> seen;  // merge residuals as the base balance left them
};

void layBase(Base& base, const RunRequest& request, std::ostream& log) {
    const std::string& path = request.basePath;
    base.problem = readProblem(request.baseProblemPath);
    checkProblem(base.problem);
    base.models = loadModels(base.problem);
    std::ostringstream quiet;
    placeMuxes(base.problem, base.models, quiet);
    std::ifstream input(path);
    if (!input) throw InputError("cannot open base solution " + path);
    std::ostringstream text;
    text << input.rdbuf();
    base.written = parseSolution(text.str(), path);
    if (base.written.incremental)
        throw InputError(path + ": an incremental run's solution holds no whole trunk to keep (its base record)");
    base.solution = readPreviousSolution(path, base.problem);
    if (base.solution.rule.empty()) throw InputError(path + ": no rule record");

    Attempt& attempt = base.attempt;
    attempt.rules = rulesNamed(base.solution.rule, path);
    static const Anchors none;
    build(attempt, base.problem, base.models, none);
    replayKnobs(attempt, base.problem, base.solution, path);
    base.anchors = anchorsByIndex(base.problem, base.solution.anchors);
    evaluateAttempt(attempt, base.problem, base.anchors);
    checkReplay(attempt, base.problem, base.solution, path);
    Balancer survey(*attempt.engine, *attempt.builder, *attempt.trunk, base.anchors);
    for (int t : attempt.built) survey.survey(t);
    base.seen = survey.records;

    // The cells as the base solution names and places them
    Naming naming = nameTrunk(base.problem, *attempt.trunk);
    size_t cells = 0;
    for (size_t t = 0; t < attempt.trunk->trees.size(); ++t)
        for (size_t i = 0; i < attempt.trunk->trees[t].nodes.size(); ++i) {
            const TreeNode& n = attempt.trunk->trees[t].nodes[i];
            if (n.buffer.empty()) continue;
            ++cells;
            const std::string& name = naming.bufferName[t][i];
            auto written = base.written.cells.find(name);
            if (written == base.written.cells.end() || written->second.master != n.buffer ||
                nanometres(written->second.x) != nanometres(n.placement.x) ||
                nanometres(written->second.y) != nanometres(n.placement.y))
                throw InputError(path + ": its trunk laid on " + request.baseProblemPath + " gives " + name + " " + n.buffer +
                                 " at " + std::to_string(n.placement.x) + " " + std::to_string(n.placement.y) +
                                 ", which the solution does not hold");
        }
    if (cells != base.written.cells.size())
        throw InputError(path + ": its trunk laid on " + request.baseProblemPath + " holds " + std::to_string(cells) +
                         " cells, the solution " + std::to_string(base.written.cells.size()));
    log << "base trunk of round " << base.written.round << " under rule " << base.solution.rule << " laid on "
        << request.baseProblemPath << ": " << cells << " cells, worst spread " << attempt.spread << " ps, trunk "
        << attempt.cap << " fF\n";
}

// The incremental trunk: the base trunk's kept part on the problem's graph,
// the released loads built again under the base's rule set, and the merges
// that then miss balanced again. Every round builds it the same way, so
// that a later round can lay its previous round's knobs on it.
void buildIncremental(Attempt& attempt, const Problem& problem, const Models& models, Base& base,
                      const std::vector<ReleaseRecord>& released) {
    std::ostringstream& log = attempt.log;
    Transfer& transfer = attempt.transfer;
    Anchors& anchors = attempt.baseAnchors;
    attempt.rules = base.attempt.rules;
    startAttempt(attempt, problem, models);
    Engine& engine = *attempt.engine;
    Builder& builder = *attempt.builder;
    Trunk& trunk = *attempt.trunk;

    // Kept buffers keep their numbers, new ones count on from the highest
    for (auto& cell : base.written.cells) {
        const std::string prefix = "dome_buf_";
        if (cell.first.compare(0, prefix.size(), prefix) != 0) continue;
        const std::string digits = cell.first.substr(prefix.size());
        if (digits.empty() || digits.find_first_not_of("0123456789") != std::string::npos || digits.size() > 9) continue;
        int number = std::stoi(digits);
        trunk.baseNames[{nanometres(cell.second.x), nanometres(cell.second.y)}] = number;
        trunk.freshName = std::max(trunk.freshName, number + 1);
    }

    transfer = transferTrunk(*base.attempt.engine, *base.attempt.trunk, base.seen, engine, builder, trunk, released,
                             attempt.lead, log);
    attempt.built = transfer.built;

    // The timer's figures of the base trunk still hold for the kept sinks.
    anchors.clear();
    for (auto& entry : base.solution.anchors) {
        const std::string& name = std::get<0>(entry.first);
        const Sink* sink = problem.sink(name);
        if (!sink || transfer.releasedSinks.count(name)) continue;
        int corner = static_cast<int>(std::find(problem.corners.begin(), problem.corners.end(), std::get<2>(entry.first)) -
                                      problem.corners.begin());
        anchors[{static_cast<int>(sink - problem.sinks.data()), std::get<1>(entry.first), corner}] = entry.second;
    }

    // Whole trees are balanced as in a first round, kept ones only where a
    // merge misses. A kept tree is retuned again while that improves it,
    // because its rebuilt branches move every merge above them and six
    // passes left the second arrangement's trunk at 12.6 ps.
    attempt.initial = std::make_unique<Balancer>(engine, builder, trunk, anchors);
    for (size_t s = 0; s < problem.sinks.size(); ++s)
        if (!transfer.releasedSinks.count(problem.sinks[s].name)) attempt.initial->keptSinks.insert(static_cast<int>(s));
    for (auto& tree : trunk.trees)
        for (auto& node : tree.nodes)
            if (!node.buffer.empty() && transfer.keptNodes.count({tree.net, node.node}))
                attempt.initial->baseCells.insert(node.node);
    for (size_t k = 0; k < attempt.built.size(); ++k) {
        int t = attempt.built[k];
        if (transfer.whole[k]) attempt.initial->balanceTree(t, log);
        else
            for (int again = 0; again < 4 && attempt.initial->retuneTree(t, transfer.seen, log) > 0; ++again) {
            }
    }
    evaluateAttempt(attempt, problem, anchors);
    Latencies baseModel = latenciesByName(base.problem, base.attempt.model);
    for (auto& entry : keptMoves(problem, transfer, baseModel, latenciesByName(problem, attempt.model)))
        attempt.moved = std::max(attempt.moved, std::fabs(entry.second.first));
}

// Incremental trunks whose rebuilt loads are led each way, side by side. The
// balance of a rebuilt branch reacts strongly to its first drop: on a moved
// pin of low_group, leading the load to its own middle kept 10 of 16
// buffers, and leading it as the whole net does kept all 16.
Attempt* buildIncrementals(std::vector<std::unique_ptr<Attempt>>& attempts, const Problem& problem, const Models& models,
                           Base& base, const std::vector<ReleaseRecord>& released, std::ostream& log) {
    for (Branch::Lead lead : {Branch::ownLoads, Branch::netLoads, Branch::branchPoint, Branch::baseLayout}) {
        attempts.push_back(std::make_unique<Attempt>());
        attempts.back()->lead = lead;
    }
    buildSideBySide(attempts, [&](Attempt& attempt) { buildIncremental(attempt, problem, models, base, released); }, log);

    // Within the skew bar first, then within the stop spread, then the one
    // that moves the kept sinks least (by more than 1 ps), then the least
    // spread
    auto name = [](const Attempt& a) {
        static const char* leads[] = {"lead to the own loads", "lead to the net loads", "lead to the branch point",
                                      "base branches laid again"};
        return std::string(leads[a.lead]);
    };
    auto describe = [](const Attempt& a, std::ostream& out) { out << ", kept sinks moved " << a.moved << " ps"; };
    auto usable = [](const Attempt& a) { return a.spread <= kSkewBar + 1e-9; };
    auto met = [](const Attempt& a) { return a.spread <= kStopSpread + 1e-9; };
    auto better = [&](const Attempt& a, const Attempt& b) {
        return usable(a) != usable(b)              ? usable(a)
               : met(a) != met(b)                  ? met(a)
               : std::fabs(a.moved - b.moved) > 1.0 ? a.moved < b.moved
                                                    : a.spread < b.spread - 1e-9;
    };
    Attempt* kept = keepBest(attempts, name, describe, better, log);
    log << name(*kept) << " kept\n" << kept->log.str();
    const Transfer& transfer = kept->transfer;
    log << "incremental trunk: " << transfer.releasedSinks.size() << " sinks released, " << transfer.branches
        << " branches built again, worst spread " << kept->spread << " ps, trunk " << kept->cap << " fF\n";
    return kept;
}

// The unmet merge with the largest residual, or null
const MergeRecord* worstUnmet(const std::map<std::pair<int, int>, MergeRecord>& records) {
    const MergeRecord* worst = nullptr;
    for (auto& entry : records) {
        const MergeRecord& record = entry.second;
        if (record.choice.met) continue;
        if (!worst || worstResidual(record.choice) > worstResidual(worst->choice) + 1e-9) worst = &record;
    }
    return worst;
}

}  // namespace

RunResult run(const RunRequest& request, std::ostream& log) {
    Problem problem = readProblem(request.problemPath);
    checkProblem(problem);
    Models models = loadModels(problem);
    {
        Graph graph = buildGraph(problem);
        log << "graph " << graph.tracks.size() << " track pieces, " << graph.nodes.size() << " nodes\n";
    }

    // Closed loop: the timer's latency of the previous round against the
    // engine's own model of it
    PreviousSolution previous;
    Correction correction;
    int round = 0;
    if (!request.correctionPath.empty()) {
        previous = readPreviousSolution(request.previousPath, problem);
        correction = readCorrection(request.correctionPath, problem);
        round = previous.round + 1;
        if (previous.rule.empty()) throw InputError(request.previousPath + ": no rule record");
        for (auto& reach : problem.reaches)
            for (size_t k = 0; k < problem.corners.size(); ++k) {
                auto key = std::make_tuple(reach.sink, reach.mode, problem.corners[k]);
                if (!correction.measured.count(key))
                    throw InputError(request.correctionPath + ": no measured record for " + reach.sink + " " + reach.mode +
                                     " " + problem.corners[k]);
                if (!previous.predicted.count(key))
                    throw InputError(request.previousPath + ": no predict record for " + reach.sink + " " + reach.mode +
                                     " " + problem.corners[k]);
            }
        log << "round " << round << " from correction of round " << correction.round << ", whose trunk was built under rule "
            << previous.rule << "\n";
    }

    // Incremental run: the base trunk first, so that a base that does not
    // lay again stops the run before anything else is built
    const bool incremental = !request.basePath.empty();
    std::unique_ptr<Base> base;
    std::vector<ReleaseRecord> released;
    if (incremental && !request.checkOnly) {
        if (!request.releasedPath.empty()) released = readReleased(request.releasedPath);
        base = std::make_unique<Base>();
        layBase(*base, request, log);
        if (round > 0 && previous.rule != base->solution.rule)
            throw InputError(request.previousPath + ": rule " + previous.rule + ", where the base trunk's is " +
                             base->solution.rule);
    }

    RunResult result;
    if (request.checkOnly) return result;
    std::vector<std::string> placed =
        incremental ? placeMuxesAs(problem, base->problem, models, log) : placeMuxes(problem, models, log);

    std::vector<std::unique_ptr<Attempt>> attempts;
    Attempt* kept = nullptr;
    Anchors anchors;
    SolutionExtras extras;
    extras.round = round;
    bool restart = false;
    if (round == 0 && incremental) {
        kept = buildIncrementals(attempts, problem, models, *base, released, log);
        anchors = kept->baseAnchors;
        for (int t : kept->built) kept->balancer().survey(t);
    } else if (round == 0) {
        kept = buildCandidates(attempts, problem, models, anchors, log);
        for (int t : kept->built) kept->balancer().survey(t);
    } else {
        // The previous trunk, rebuilt under its rule set with its knobs
        static const Anchors none;
        if (incremental) {
            kept = buildIncrementals(attempts, problem, models, *base, released, log);
        } else {
            attempts.push_back(std::make_unique<Attempt>());
            kept = attempts.back().get();
            kept->rules = rulesNamed(previous.rule, request.previousPath);
            build(*kept, problem, models, none);
        }
        replayKnobs(*kept, problem, previous, request.previousPath);
        Anchors before = anchorsByIndex(problem, previous.anchors);
        evaluateAttempt(*kept, problem, before);
        checkReplay(*kept, problem, previous, request.previousPath);
        log << "round " << round << " keeps the trunk of rule " << previous.rule << ", worst spread " << kept->spread
            << " ps as the previous round predicted it\n";

        // Merge residuals as the previous round saw them
        Balancer seen(*kept->engine, *kept->builder, *kept->trunk, before);
        for (int t : kept->built) seen.survey(t);

        // Anchors: the timer's latency against the model latency of the
        // trunk it timed. Where the model moved by more than 2 ps since the
        // anchor before, the timer's change over the model's change becomes
        // the sink's gain, which re-measures whatever knob moved.
        for (auto& entry : kept->model) {
            auto key = std::make_tuple(problem.sinks[std::get<0>(entry.first)].name, std::get<1>(entry.first),
                                       problem.corners[std::get<2>(entry.first)]);
            auto measured = correction.measured.find(key);
            if (measured == correction.measured.end()) continue;
            Anchor anchor;
            anchor.model = entry.second.rise;
            anchor.measured = measured->second.latency;
            anchor.slewExcess = std::max(0.0, measured->second.slew - entry.second.riseSlew);
            auto old = previous.anchors.find(key);
            if (old != previous.anchors.end()) {
                anchor.gain = old->second.gain;
                double moved = anchor.model - old->second.model;
                if (std::fabs(moved) > 2.0)
                    anchor.gain = std::min(2.0, std::max(0.5, (anchor.measured - old->second.measured) / moved));
            }
            anchors[entry.first] = asWritten(anchor);
        }

        // Retune the merges that miss under the corrected anchors
        kept->retune = std::make_unique<Balancer>(*kept->engine, *kept->builder, *kept->trunk, anchors);
        if (incremental) {
            // The kept sinks' branches stay as the incremental trunk holds
            // them in every round, not only in its first.
            kept->retune->keptSinks = kept->initial->keptSinks;
            kept->retune->baseCells = kept->initial->baseCells;
        }
        int retuned = 0;
        for (int t : kept->built) retuned += kept->retune->retuneTree(t, seen.records, log);
        evaluateAttempt(*kept, problem, anchors);
        log << "retuned " << retuned << " merges, worst spread " << kept->spread << " ps, trunk " << kept->cap << " fF\n";

        // Rebuild only where the kept tree cannot meet and the new trunk has
        // rounds left to be retuned in
        const MergeRecord* worst = kept->spread > kStopSpread + 1e-9 ? worstUnmet(kept->retune->records) : nullptr;
        if (worst) {
            const Node& at = kept->engine->graph.nodes[worst->node];
            std::ostringstream where, reason;
            where << std::fixed << std::setprecision(2) << at.x << " " << at.y;
            std::string sides;
            for (auto& names : worst->sides) sides += (sides.empty() ? "[" : " [") + names + "]";
            reason << std::fixed << std::setprecision(2) << "no retune meets the 0.5 ps tolerance, residual";
            for (size_t k = 0; k < worst->choice.residual.size(); ++k)
                reason << " " << problem.corners[k] << " " << worst->choice.residual[k];
            reason << " ps";
            // A rebuilt trunk is retuned for two rounds before it may be
            // rebuilt again, since a new tree's first pass is rarely its
            // best and rebuilding on it redrew the tree every round.
            bool settling = previous.built > 0 && round - previous.built <= 2;
            if (request.roundsLeft >= 2 && !settling && !incremental) {
                log << "rebuild in round " << round << " at the merge at " << where.str() << " " << sides << ": "
                    << reason.str() << "\n";
                extras.records.push_back("rebuild " + where.str() + " " + reason.str());
                std::vector<std::unique_ptr<Attempt>> candidates;
                Attempt* rebuilt = buildCandidates(candidates, problem, models, anchors, log);
                for (int t : rebuilt->built) rebuilt->balancer().survey(t);
                attempts.insert(attempts.end(), std::make_move_iterator(candidates.begin()),
                                std::make_move_iterator(candidates.end()));
                kept = rebuilt;
                restart = true;
            } else {
                log << "rebuild refused in round " << round << " at the merge at " << where.str() << " " << sides << ": "
                    << reason.str() << ", " << request.roundsLeft << " rounds left";
                if (settling) log << ", trunk rebuilt in round " << previous.built;
                if (incremental) log << ", an incremental run keeps its trunk";
                log << "\n";
            }
        }
        if (!restart) extras.records.push_back("retune " + std::to_string(retuned));
    }

    Engine& engine = *kept->engine;
    Trunk& trunk = *kept->trunk;
    Balancer& balancer = kept->balancer();
    Evaluation& evaluation = kept->evaluation;
    log << "worst spread " << kept->spread << " ps, trunk " << kept->cap << " fF\n";
    if (evaluation.worstSlew > engine.slewTarget)
        log << "warning: predicted slew " << evaluation.worstSlew << " ps exceeds the planned " << engine.slewTarget
            << " ps\n";

    extras.records.insert(extras.records.begin(), "rule " + kept->rules.name());
    extras.records.insert(extras.records.begin() + 1, "built " + std::to_string(restart || round == 0 ? round : previous.built));
    extras.records.insert(extras.records.begin() + 2, placed.begin(), placed.end());
    if (incremental)
        extras.records.insert(extras.records.begin() + 2,
                              "base " + std::to_string(base->written.round) + " " + base->solution.rule);
    for (auto& line : latestRecords(engine, trunk)) {
        extras.records.push_back(line);
        log << line << "\n";
    }
    for (auto& line : spreadLines(problem, evaluation.predictions, nullptr)) log << "spread " << line << "\n";
    // After a rebuild the anchors restart on the new trunk, so the next
    // round sees no model movement and keeps each gain as it was.
    for (auto& entry : anchors) {
        Anchor anchor = entry.second;
        if (restart) {
            auto model = kept->model.find(entry.first);
            auto predicted = evaluation.predictions.find(entry.first);
            if (model != kept->model.end() && predicted != evaluation.predictions.end()) {
                anchor.model = model->second.rise;
                anchor.measured = predicted->second.rise;
            }
            anchor = asWritten(anchor);
        }
        std::ostringstream record;
        record << "anchor " << problem.sinks[std::get<0>(entry.first)].name << " " << std::get<1>(entry.first) << " "
               << problem.corners[std::get<2>(entry.first)] << " " << std::fixed << std::setprecision(3)
               << anchor.model << " " << anchor.measured << " " << anchor.gain;
        extras.records.push_back(record.str());
    }
    for (auto& line : trunkRecords(engine, trunk, evaluation)) {
        extras.records.push_back(line);
        log << line << "\n";
    }
    for (auto& line : missRecords(problem, evaluation.predictions, balancer.records, engine.graph)) {
        extras.records.push_back(line);
        log << line << "\n";
        result.missed = true;
    }
    for (auto& line : knobRecords(problem, engine.graph, trunk)) extras.records.push_back(line);
    log << "trunk wire " << evaluation.wireCap << " fF, pins " << evaluation.pinCap << " fF, buffers "
        << evaluation.buffers << ", worst slew " << evaluation.worstSlew << " ps\n";

    std::vector<std::string> shorts = checkGeometry(engine, trunk);
    if (!shorts.empty()) {
        std::string message = shorts.front();
        for (size_t i = 1; i < shorts.size() && i < 4; ++i) message += "; " + shorts[i];
        throw NoSolution(message);
    }

    std::ostringstream solution, spef;
    writeSolution(solution, engine, trunk, evaluation, extras);
    writeSpef(spef, engine, trunk);
    result.solution = solution.str();
    result.spef = spef.str();

    // What the incremental run kept, changed and moved against its base,
    // ahead of the summary
    if (incremental) {
        WrittenSolution now = parseSolution(result.solution, "the solution");
        std::string lines;
        Latencies baseModel = latenciesByName(base->problem, base->attempt.model);
        Latencies model = latenciesByName(problem, kept->model);
        for (auto& line : deltaRecords(problem, base->problem, base->written, now, kept->transfer, baseModel, model)) {
            lines += line + "\n";
            if (line.compare(0, 6, "delta ") != 0) log << line << "\n";
        }
        size_t at = result.solution.rfind("\nsummary ");
        result.solution.insert(at == std::string::npos ? result.solution.size() : at + 1, lines);
    }
    return result;
}

}  // namespace dome
